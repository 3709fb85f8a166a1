source [file join [file dirname [info script]] setup.tcl]

# ROUTED PARTITION PICTURE
# Signal routing, cells and macros without the supply straps and the reserved bands' blockages.
read_db $out/6_final.odb
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $out/6_final.png
