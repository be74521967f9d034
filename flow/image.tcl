# Picture of a placed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the whole die
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
