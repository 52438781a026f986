# frl_bridge layout picture

source [file join [file dirname [info script]] .. lib.tcl]
read_kit_lefs
read_def $::env(PICTURE_DEF)

# Draw macros, pins and signal wires without the grid
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
