# ============================================================================
# spef.tcl    Routed parasitics at the slow and fast corners
# ============================================================================

source flow/views/views.tcl

set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "build/signoff/parasitics"}]
set note       $views_dir/parasitics.txt

# The sign-off extraction is taken when it exists for both corners and is
# newer than the database. Otherwise the block is extracted here with the
# platform's nominal rules, and both corners get that one extraction.
set signoff_files {}
foreach corner {slow fast} {
    set path $parasitics/[corner_name $corner].spef
    if {[file exists $path] && [file size $path] > 0 && [file mtime $path] >= [file mtime $views_database]} {
        lappend signoff_files $corner $path
    }
}

if {[dict size $signoff_files] == 2} {
    dict for {corner path} $signoff_files {
        file copy -force $path $views_dir/${top}_[corner_name $corner].spef
    }
    set source "parasitics from the sign-off extraction in $parasitics"
} else {
    read_database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $views_dir/${top}_[corner_name $corner].spef.new
        file rename -force $views_dir/${top}_[corner_name $corner].spef.new $views_dir/${top}_[corner_name $corner].spef
    }
    set source "parasitics extracted in the session with the platform's nominal rules for both corners, since $parasitics holds no sign-off extraction newer than $views_database"
}

set handle [open $note w]
puts $handle $source
close $handle
puts "SPEF ok: $source"
