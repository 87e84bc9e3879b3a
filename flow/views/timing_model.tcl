# ============================================================================
# timing_model.tcl    Liberty timing model of the chip, one corner
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set corner [require VIEWS_CORNER]

read_corner $corner
read_db   [require VIEWS_ODB]
read_spef [require VIEWS_SPEF]
read_sdc  [require VIEWS_MODEL_SDC]

write_timing_model -library_name plywood_$corner -cell_name plywood \
    [require VIEWS_OUT]/plywood_$corner.lib
