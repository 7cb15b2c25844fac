# Synthesis takes: top, file list, SDC, output folder, threads.
SYNTHESIS = gatesyn tools/synth.tcl

# Layout runs one stage script and exits; the script sets its own thread count.
LAYOUT = laypnr -exit

# Pictures and the floorplan check use the open tools.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Four-state simulation takes: work folder, bench top, file list, plusargs.
FOURSTATE = tools/fourstate.sh
