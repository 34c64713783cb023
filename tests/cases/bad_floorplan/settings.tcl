# Layout settings with signals above M7

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set signal_layers {M2 M9}
