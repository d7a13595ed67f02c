# Shared by the hand-off scripts

set top $::env(TOP)
set out $::env(OUT)

# The writers start a file with a line that names the tool and its build.
# That line is replaced by one naming the make target and the script, so a
# rebuild of an unchanged layout gives the same file. An edit proc may
# return a changed line, or nothing to drop it.
proc finish_view {written path header {edit {}}} {
    set source [open $written]
    set target [open $path w]
    puts $target $header
    while {[gets $source line] >= 0} {
        if {[string match "*generated-by:*" $line]} {
            continue
        }
        set lines [expr {$edit eq "" ? [list $line] : [$edit $line]}]
        foreach kept $lines {
            puts $target $kept
        }
    }
    close $source
    close $target
    file delete $written
}
