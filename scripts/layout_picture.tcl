# Writes a picture of a placed or routed layout from its DEF, without the supply grid,
# which would hide the cells.
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (technology LEF first), PICTURE_WIDTH
foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# grid off, in memory only
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)
