# CELL MODELS
# The kit models only the RVT cells. The LVT and SLVT cells have the same function, so the run-time library
# repeats each RVT file under the other two suffixes. The files guard their primitives with ifdefs, so the
# repeated primitives are read once.
proc write_cell_models {kit_folder file} {
    set groups {INVBUF SIMPLE AO OA SEQ}
    set out [open $file w]
    foreach group $groups {
        set sources [glob -nocomplain $kit_folder/asap7sc7p5t_${group}_RVT_*.v]
        if {[llength $sources] != 1} {
            close $out
            error "cell models: [llength $sources] files for $group in $kit_folder"
        }
        set in [open [lindex $sources 0]]
        set text [read $in]
        close $in
        foreach flavour {R L SL} {
            regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour renamed
            puts $out $renamed
        }
    }
    close $out
}
