# Every path from one clock to another must end under a set_max_delay, with no hold check between the clocks.
# Run with openroad -exit, after setting SDC_CHECK_DB (a database) and SDC_CHECK_SDC (the constraints of one mode).
set database $::env(SDC_CHECK_DB)
set constraints $::env(SDC_CHECK_SDC)

# LIBRARIES
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $nldm/asap7sc7p5t_*VT_SS_nldm_2*.lib*]
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    lappend libs $nldm/$macro.lib
}
foreach lib [lsort $libs] {
    read_liberty $lib
}

read_db $database
source $constraints

# CROSSINGS
set misses 0
set crossings 0
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }

        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            incr crossings
            if {![$end is_path_delay]} {
                puts "unbounded: $launch to $capture at [get_full_name [[$end vertex] pin]]"
                incr misses
            }
        }

        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            puts "hold checked: $launch to $capture at [get_full_name [[$end vertex] pin]]"
            incr misses
        }
    }
}

puts "crossing endpoints: $crossings, misses: $misses"
if {$crossings == 0 || $misses > 0} {
    puts "CROSSING BOUNDS FAIL"
    exit 1
}
puts "CROSSING BOUNDS PASS"
