# -----------------------------------------------------------------------------
# write_views_timing.tcl : timing model of the routed slice at one corner
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The top reads the model's arcs one input at a time, as the block's own
# timing does. With joint inputs the writer took the two inputs of a gate
# that carry one signal as switching together, which made the early arc of
# host_wb_data[63] 11.7 ps short at SS.
set_joint_inputs 0

# =============================================================================
# Adder sums through the carry
# =============================================================================

# The writer follows no arc that starts at an output pin, so it loses the
# path from an adder input through CON to SN (10.3 ps on host_snp_rsp_ready
# at SS). Each A, B or CI to SN arc is given that path's delay where it is
# longer (late) or shorter (early). A transition that an arc lacks reads 0.
set assigned 0
foreach adder [get_cells -filter "ref_name =~ FAx1* || ref_name =~ HAxp5*" *] {
  set carry [get_pins [get_full_name $adder]/CON]
  set sum   [get_pins [get_full_name $adder]/SN]
  foreach input [get_pins -of_objects $adder -filter "direction == input"] {
    set direct [get_timing_edges -from $input -to $sum]
    set first  [get_timing_edges -from $input -to $carry]
    set second [get_timing_edges -from $carry -to $sum]
    foreach edge {rise fall} carry_edge {fall rise} {
      foreach kind {max min} {
        set delays {}
        foreach edges [list $direct $first $second] transition [list $edge $carry_edge $edge] {
          set values [lmap arc $edges {expr {double([get_property $arc delay_${kind}_$transition])}}]
          lappend delays [lsearch -all -inline -not -exact $values 0.0]
        }
        lassign $delays through_direct through_first through_second
        if {![llength $through_direct] || ![llength $through_first] || ![llength $through_second]} {
          continue
        }
        set delay [tcl::mathfunc::$kind {*}$through_direct]
        set carried [expr {[tcl::mathfunc::$kind {*}$through_first] + [tcl::mathfunc::$kind {*}$through_second]}]
        if {[tcl::mathfunc::$kind $delay $carried] != $delay} {
          set_assigned_delay -cell -$edge -$kind -from $input -to $sum $carried
          incr assigned
        }
      }
    }
  }
}
puts "views: $assigned adder sum arcs take the path through the carry"

# =============================================================================
# Model
# =============================================================================

# The arcs from a clock to an output come out nominal, with or without the
# derates above, while the setup and hold checks carry them. The top applies
# its own OCV to the slice (RMC Slice Integration Notes, section 1.2).
set model $::env(VIEWS_LIB)
write_timing_model -library_name [file rootname [file tail $model]] $model
