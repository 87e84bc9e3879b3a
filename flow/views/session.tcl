# ============================================================================
# session.tcl    Settings and corner libraries for the view sessions
# ============================================================================

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------
# Corner names are those of sign-off. The SRAM's fast view is characterized at
# -55 C, the cells' and pads' at -40 C.
proc corner_libraries {corner} {
    set platform [require FLOW_HOME]/platforms/ihp-sg13g2/lib
    set sram     [require PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
    switch $corner {
        slow_1p08V_125C {
            return [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         ${sram}_slow_1p08V_125C.lib]
        }
        typ_1p20V_25C {
            return [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $platform/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                         ${sram}_typ_1p20V_25C.lib]
        }
        fast_1p32V_m40C {
            return [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $platform/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         ${sram}_fast_1p32V_m55C.lib]
        }
    }
    puts "views: FAIL, unknown corner $corner"
    exit 1
}

proc read_corner {corner} {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}
