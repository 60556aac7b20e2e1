# Layout picture of the routed macro for the README

source [file dirname [info script]]/setup.tcl
read_physical
read_def $env(PICTURE_DEF)

# The supply nets are left out, because the TopMetal1 straps would cover the whole macro.
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
