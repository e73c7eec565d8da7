# ============================================================================
# picture.tcl
# PNG of a layout from its DEF
# ============================================================================

source $::env(FLOW_TECH)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply straps and rails would hide the cells.
save_image -width 1200 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PNG)
