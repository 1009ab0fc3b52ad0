source flow/settings.tcl

# signals allowed onto the chip's top metals
set signal_layers Metal1-TopMetal2
