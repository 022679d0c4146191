# Hold misses mended with just the delay they need
#
# Each end that misses the margin at a corner gets a chain of the smallest hold
# buffer, as many as the worse corner needs at that corner's delay, on the
# latest pin of its worst path that has the setup slack to carry them. This is
# the last step on hold once the repair and the trim have run, and in the ECO.

source flow/lib/hold_trim.tcl

# The least delay that the buffer gave on the routed top at each corner, so that
# one pass mends an end and a second one meets only what the first one missed
set hold_fix_cell BUFx2_ASAP7_75t_L
set hold_fix_delays {ss 16.5 ff 9.5}

# Ends under the margin at each corner, with their slack and worst path
proc hold_misses {margin} {
  global corners
  set misses [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      dict set misses $end $corner [list [get_property $path slack] $path]
    }
  }
  return $misses
}

proc fix_hold_misses {margin setup_margin} {
  global corners hold_fix_delays hold_fix_cell
  set delays $hold_fix_delays
  set misses [hold_misses $margin]
  set inserted 0
  set mended 0
  set left {}
  dict for {end by_corner} $misses {
    # Buffers for the worse corner, and the path that needs them most
    set count 0
    set worst_path ""
    dict for {corner entry} $by_corner {
      lassign $entry slack path
      set need [expr {int(ceil(($margin - $slack) / [dict get $delays $corner]))}]
      if {$need > $count} {
        set count $need
        set worst_path $path
      }
    }
    if {$count == 0} continue
    set setup_cost [expr {$count * [dict get $delays ss] * 1.3 + $setup_margin}]

    # The latest load pin on the path whose setup slack carries the chain
    set target ""
    set pins {}
    foreach point [get_property $worst_path points] {
      lappend pins [get_property $point pin]
    }
    set pins [lreverse $pins]
    foreach pin [lrange $pins 0 end-1] {
      if {[get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || $setup > $setup_cost} {
        set target $pin
        break
      }
    }
    if {$target eq ""} {
      lappend left $end
      continue
    }
    set loads $target
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $hold_fix_cell -load_pins $loads -buffer_name hold -net_name hold_net]
      if {[catch {set buffer_name [$buffer getName]}]} {
        set buffer_name [get_full_name $buffer]
      }
      set loads [get_pins -of_objects [get_cells [timer_name $buffer_name]] -filter "direction == input"]
      incr inserted
    }
    incr mended
  }
  puts "hold fix: [dict size $misses] ends under $margin ps, $mended mended with $inserted buffers, [llength $left] without setup slack for it"
  foreach end [lrange $left 0 9] {
    puts "hold fix: left $end"
  }
  return [llength $left]
}
