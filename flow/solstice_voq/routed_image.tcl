foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Signal and clock wires over the cells and partitions. Supply nets and fill
# cells stay hidden, because at this scale they cover the rest.
set view {}
foreach {control visible} {
  * false
  Layers/* true
  Nets/* true
  Nets/Power false
  Nets/Ground false
  Instances/* true
  Instances/Physical/* false
  {Shape Types/*} true
  {Misc/Scale bar} true
} {
  lappend view -display_option [list $control $visible]
}
save_image {*}$view -width 1200 $::env(IMAGE_PNG)
