# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Leave out the supply wires and met5, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
    }
}

# Draw at 1 um a pixel, the least at which cells are drawn at all
save_image -resolution 1.0 -display_option {Layers/met5 false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
