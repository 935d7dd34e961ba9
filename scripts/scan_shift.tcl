# Netlist of the latest layout database of LEVEL, for the scan shift simulation

set level $::env(LEVEL)
set build $::env(BUILD_ROOT)/$level
set out $::env(CHECK_OUT)

# Latest stage
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
} else {
    # A later stage older than the placement is left over from an earlier run and is passed over.
    set database ""
    set placed [expr {[file exists $build/place.odb] ? [file mtime $build/place.odb] : 0}]
    foreach stage {final route clock place} {
        if {[file exists $build/$stage.odb] && [file mtime $build/$stage.odb] >= $placed} {
            set database $build/$stage.odb
            break
        }
    }
}
if {$database eq "" || ![file exists $database]} {
    puts "scan shift: no layout database of $level under $build"
    exit 1
}

read_db $database
file mkdir $out
write_verilog $out/netlist.v
set handle [open $out/netlist.source w]
puts $handle $database
close $handle
puts "scan shift: $level netlist from $database"
