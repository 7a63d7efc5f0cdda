# ==============================================================================
# corner_sdc.tcl : zconv written constraints for one corner
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

lassign $argv source corner target
if {$target eq ""} {
    puts "usage: tclsh corner_sdc.tcl SOURCE.sdc CORNER TARGET.sdc"
    exit 1
}

set in [open $source]
set lines [split [read $in] "\n"]
close $in

# Driving cells named by the constraints
set wanted {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M.*\s-lib_cell\s+(\S+)} $line -> cell]} { dict set wanted $cell {} }
}

# Libraries of the corner that hold each driving cell
foreach file [library_files $corner] {
    set in [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $in }
    set text [read $in]
    close $in
    if {![regexp {\mlibrary\s*\(\s*"?([^\s")]+)} $text -> library]} {
        puts "no library name in $file"
        exit 1
    }
    foreach cell [dict keys $wanted] {
        if {[regexp "\\mcell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $cell]\"?\\s*\\)" $text]} {
            dict lappend wanted $cell $library
        }
    }
}
dict for {cell libraries} $wanted {
    if {[llength $libraries] != 1} {
        puts "driving cell $cell is in [llength $libraries] libraries at $corner: $libraries"
        exit 1
    }
}

# The written file lists the libraries of every corner in its header, which
# would mislead at one corner.
set out {}
set rewritten 0
foreach line $lines {
    if {[string match "# libraries:*" $line]} {
        lappend out "# libraries: $corner only, input driver from [join [lsort -unique [concat {*}[dict values $wanted]]] {, }]"
        continue
    }
    if {[regexp {^\s*set_driving_cell\M.*\s-lib_cell\s+(\S+)} $line -> cell]} {
        set library [dict get $wanted $cell]
        if {![regsub {\s-library\s+\S+} $line " -library $library" line]} {
            regsub {\s-lib_cell\s} $line " -library $library -lib_cell " line
        }
        incr rewritten
    }
    lappend out $line
}

set file [open $target.new w]
puts -nonewline $file [join $out "\n"]
close $file
file rename -force $target.new $target
puts "$target: $rewritten set_driving_cell lines name [join [lsort -unique [concat {*}[dict values $wanted]]] {, }]"
