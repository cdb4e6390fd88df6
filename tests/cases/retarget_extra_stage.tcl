# Re-targeting path with added input registers

# The re-targeting check must fail this netlist. Each fail and measurement
# input gets three more link-domain registers behind its pad, so every
# result reaches the core three link cycles (60 ns) later. One register
# would not be enough, because the bench measures 160 ns at the ports
# against the bound of 201.7 ns.
source flow/config.tcl
set netlist $::env(RETARGET_NETLIST)
set bad_netlist $::env(RETARGET_BAD_NETLIST)
set stages 3

# Read the netlist with the kit's views
read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib(slow)
read_liberty $pad_lib(slow)
foreach lib $sram_lib(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set register_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]

# Find the register that captures a net, through any buffers
proc capture_register {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    error "no register captures [$net getName]"
}

# Insert the registers behind each input pad
set ports {fail_valid meas_valid meas_first}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend ports "fail_site\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "meas_data\[$bit\]"
}
foreach port $ports {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        error "no pad on port $port"
    }
    set pad_pin [$pad findITerm p2c]
    set pad_net [$pad_pin getNet]
    set capture [capture_register $pad_net]
    set clock_net [[$capture findITerm CLK] getNet]
    set reset_net [[$capture findITerm RESET_B] getNet]

    # Move the pad's loads behind the new registers
    set loads {}
    foreach iterm [$pad_net getITerms] {
        if {$iterm ne $pad_pin} {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    set previous $pad_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "extra_stage_${stage}_[string map {[ _ ] _} $port]"
        set inst [odb::dbInst_create $block $register_master $name]
        set output [odb::dbNet_create $block ${name}_q]
        [$inst findITerm D] connect $previous
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm Q] connect $output
        set previous $output
    }
    foreach iterm $loads {
        $iterm connect $previous
    }
    puts "negative: $port passes $stages more registers on [$clock_net getName] before [$capture getName]"
}

write_verilog $bad_netlist
puts "negative: wrote $bad_netlist"
