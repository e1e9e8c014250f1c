source flow/setup.tcl

# The picture is drawn from the DEF, since the viewer can't read the router's database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# Cells, macros and signal routing, without the supply mesh on M8 and M9 or the fill
set resolution 0.25
if {[info exists env(IMAGE_RESOLUTION)]} {
    set resolution $env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {{Layers/M8} false} -display_option {{Layers/M9} false} \
    -display_option {{Layers/V8} false} -display_option {{Instances/Physical/Fill cell} false} $env(IMAGE_PNG)
