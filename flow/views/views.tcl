# ============================================================================
# views.tcl    Paths and corners shared by the view scripts
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set views_dir      build/views
set views_database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]

file mkdir $views_dir

# Sign-off names each corner by its cell library.
proc corner_name {corner} {
    return [lindex [dict get $::corner_suffix $corner] 0]
}

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
}

# Only the kit's own views are read. The flow's run-time copies of the
# SRAM views differ in their slew limits alone, and are not needed here.
proc read_corner {corner} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

proc read_database {} {
    require_file $::views_database
    read_db $::views_database
}

# A header line naming the generator goes on top of every written view.
proc add_header {path header comment} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    lassign $comment open close
    set handle [open $path.new w]
    puts $handle [string trim "$open $header $close"]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.new $path
}
