# Second ECO round, on the extraction of the first round's layout
set ::env(ECO_ROUND) 2
source flow/eco.tcl
