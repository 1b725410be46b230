SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version
