# Names that match nothing and check_setup findings of an SDC on one database
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)

utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set unmatched [regexp -all -inline -line {^.*STA-\d+.* not found.*$} [utl::redirectStringEnd]]

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [utl::redirectStringEnd]]

if {[llength $unmatched] || $findings ne ""} {
    puts [join $unmatched "\n"]
    puts $findings
    utl::error FLW 811 "[file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)] is not clean."
}
utl::info FLW 812 "[file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)] is clean."
