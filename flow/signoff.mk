.PHONY: signoff signoff-record

# every level from RTL to GDS, the sign-off command with the release bars on each, then the own checks
signoff:
	scripts/signoff.sh release

# every level from RTL to GDS and the figures of runs/signoff.csv renewed, to commit before a release
signoff-record:
	scripts/signoff.sh record
