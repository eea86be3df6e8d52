set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(d\[0\])" {4e+08 0.5}
set "::so::activity(d\[1\])" {8e+08 0.5}
set "::so::activity(unit.gate.CLK)" {2e+09 0.5}
set "::so::activity(unit.gate.ENA)" {8e+08 0.5}
set "::so::activity(unit.gate.GCLK)" {1e+09 0.25}
set "::so::activity(unit.count_q\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(unit.count_q\[0\]\$_DFF_P_.QN)" {2e+08 0.5}
set "::so::activity(unit.count_q\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(unit.count_q\[1\]\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(unit.value_q\$_DFF_P_.CLK)" {1e+09 0.25}
set "::so::activity(unit.value_q\$_DFF_P_.QN)" {5e+07 0.5}
set "::so::activity(pin_d\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(pin_d\[1\]\$_DFF_P_.QN)" {8e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
