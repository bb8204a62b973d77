create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name sns_clk -period 20000 [get_ports sns_clk]

# sign-off holds scan_en low in this mode; synthesis and layout leave it free so
# that the shift paths get hold repair
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] hie.sdc]
