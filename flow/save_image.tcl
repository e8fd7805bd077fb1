foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Cells, macros and keep-outs. Supply rails and straps stay hidden, because at
# this scale they cover the cells. The view goes with save_image, since the
# display controls of the viewer need the GUI.
set view {}
foreach {control visible} {
    * false
    Layers/* false
    Instances/* true
    Instances/Physical/* false
    Blockages/* true
    {Shape Types/*} true
    {Misc/Scale bar} true
} {
    lappend view -display_option [list $control $visible]
}
save_image {*}$view -width 520 $::env(IMAGE_PNG)
