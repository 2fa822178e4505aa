# ============================================================================
# layout_image.tcl  Picture of a layout stage from its DEF
# ============================================================================
# openroad -exit scripts/layout/layout_image.tcl, with DEF_FILE, IMAGE_FILE
# and the layout variables of flow/flow.mk in the environment.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh would hide the cells: it is dropped from this session only
if {[info exists ::env(IMAGE_SUPPLY)] && !$::env(IMAGE_SUPPLY)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            $net destroySWires
        }
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
