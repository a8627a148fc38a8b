# The mean register arrival of the partition alone, from its clk pin, at each
# corner. The partition is timed in a session of its own for each corner, all
# at once, since it cannot be linked beside the top's abstract of it. Its
# clock port is driven as the top drives it, by a 16x buffer: behind the SDC's
# 4x driving cell the depth read 1.94 ns at the slow corner against 1.60 ns
# in flat timing, and the partitions' registers came 0.45 ns early. Views
# from the partition's placement or tree have no netlist beside them, and the
# midpoint of the clock tree paths in its timing views stands in.
proc partition_depths {views corners stem} {
  set depths [dict create]
  if {![file readable $views/6_final.v] || ![file readable $views/6_final.spef]} {
    utl::warn FLW 928 "No partition netlist in $views, so its insertion is taken from its views"
    foreach corner $corners {
      set file [open $views/mgi_channel_$corner.lib]
      set view [read $file]
      close $file
      set total 0.0
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "pin\\(\"clk\"\\).*?timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          $view -> path]} {
          utl::error FLW 929 "The partition's $corner view has no $kind on clk"
        }
        set total [expr {$total + $path}]
      }
      dict set depths $corner [expr {$total / 2.0}]
    }
    return $depths
  }

  set runs {}
  foreach corner $corners {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set log $::env(LOG_DIR)/${stem}_partition_insertion_$corner.log
    set spef [corner_spef $views/6_final.spef $corner $::env(OBJECTS_DIR)/${stem}_partition_$corner.spef]
    set run [open "|sta -no_init -no_splash -threads 1 >& $log" w]
    puts $run [subst -nocommands {
      read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
      foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/\${macro}_$sram_suffix.lib
      }
      read_verilog $views/6_final.v
      link_design mgi_channel
      read_spef $spef
      set ::clock_tree_built 1
      source $::env(PROJECT_ROOT)/constraints/mgi_channel_func.sdc
      set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports clk]
      set_propagated_clock [all_clocks]
      lassign [::clock_arrival::measure clk] name pins means
      puts "INSERTION $corner [sta::time_sta_ui [lindex [dict values \$means] 0]] [dict size \$pins]"
      exit
    }]
    flush $run
    lappend runs $run $log
  }
  foreach {run log} $runs {
    set failed [catch {close $run}]
    set file [open $log]
    set text [read $file]
    close $file
    if {$failed || ![regexp {INSERTION (\S+) (\S+) (\d+)} $text -> corner depth registers]
        || $registers == 0} {
      utl::error FLW 923 "The partition's clock insertion could not be timed: [string range $text end-400 end]"
    }
    dict set depths $corner $depth
  }
  return $depths
}
