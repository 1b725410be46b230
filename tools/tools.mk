SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
