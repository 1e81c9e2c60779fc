# Layout picture of a placed or routed level, from its DEF
#
# The layout tool draws no pictures, so this runs in the open tool, which
# reads the DEF with the kit's and the level's LEFs.

set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply grid would hide the cells. Cells are drawn only where a pixel
# covers under about a quarter of a micron, so the top shows its blocks alone.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PNG)
