# Equivalence takes: top, file list, placed database, synthesis hints, output folder, threads,
# clocks, then the Liberty files with the cells first.
EQUIVALENCE = tools/equiv.sh

# commands that CI needs on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
