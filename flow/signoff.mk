.PHONY: signoff

# every level from RTL to GDS, the sign-off command on each, then the own checks
signoff:
	scripts/signoff.sh
