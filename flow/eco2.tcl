# Second ECO round, on the first round's database
#
# A skew buffer in front of some registers of a leaf takes load off the leaf
# net, whose other registers then come a few ps earlier and can fall out of
# the skew window themselves (24 registers after the first round in run 036).
source [file join [file dirname [info script]] eco.tcl]
