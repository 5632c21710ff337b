# Flow settings with signals routed up to M9

source flow/settings.tcl
set signal_layers {M2 M9}
