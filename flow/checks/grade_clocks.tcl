# every clock of the session against the sign-off run whose parasitics it
# reads, so that one grade is never timed with the other grade's figures;
# the period is read back from the timer, not from the environment
proc check_grade_clocks {check sdc} {
    if {![file readable $sdc]} {
        puts "$check: sign-off's constraints $sdc are missing"
        exit 1
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $text]
    if {[llength $clocks] == 0} {
        puts "$check: no clock in $sdc"
        exit 1
    }
    foreach {line name period} $clocks {
        set clock [get_clocks -quiet $name]
        if {[llength $clock] == 0} {
            puts "$check: clock $name of sign-off's run is not in the session"
            exit 1
        }
        set ours [get_property $clock period]
        if {abs($ours - $period) > 0.0005} {
            puts [format "%s: %s period %.4f ns, sign-off's run %.4f ns (%s)" $check $name $ours $period $sdc]
            exit 1
        }
    }
    puts "$check: clocks as in $sdc"
}
