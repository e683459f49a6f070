# LOOP REGISTERS
# Each loop is closed by a set of registers that synthesis keeps under their
# RTL names: the queue's counts and occupancy flags for the select loop, and
# each lane's run register for its merge loop. The other sets feed a loop
# from outside. For the select loop these are the expander state behind
# lane_ready with the crossbar's blocked flag, and the ingress and sequencer
# port registers whose events the store decision adds to the counts. For a
# merge loop they are the merge stage, the last written word and the shadow.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc loop_definitions {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp {^lane\[(\d+)\]\.reassembler\.run_} [plain_name $inst] -> lane]} {
      dict set lanes $lane 1
    }
  }

  set loops [list select \
    {^queue\.(fifo_count|region_count|fifo_room|fifo_empty|region_room|bucket_occupied|lane_busy)\[} \
    [dict create \
      entry {^(lane\[\d+\]\.expander\.(popped_valid|read_valid|fifo_count)|crossbar\.blocked)} \
      store {^(ingress|sequencer_port)\.}]]
  foreach lane [lsort -integer [dict keys $lanes]] {
    lappend loops merge_$lane "^lane\\\[$lane\\\]\\.reassembler\\.run_" \
      [dict create entry "^lane\\\[$lane\\\]\\.reassembler\\.(merge_|last_|shadow\\.macro)"]
  }
  return $loops
}

proc insts_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# A flop's data pins are its inputs other than the clock and the scan pins.
proc data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SE SI}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# CONES
# The walk stops at flops, clock gates and macros, so a cone holds the
# combinational cells between two register stages only.
proc fanout_cone {starts} {
  set seen {}
  set pending $starts
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && ![is_boundary $cell] && ![dict exists $seen $cell]} {
            dict set seen $cell 1
            lappend next $cell
          }
        }
      }
    }
    set pending $next
  }
  return $seen
}

proc fanin_cone {ends} {
  set seen {}
  set pending {}
  foreach inst $ends {
    lappend pending {*}[data_pins $inst]
  }
  while {[llength $pending]} {
    set next {}
    foreach iterm $pending {
      if {[set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && ![is_boundary $cell] && ![dict exists $seen $cell]} {
          dict set seen $cell 1
          foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pending $next
  }
  return $seen
}

# A loop's cells are its closing registers and every cell that lies both in
# their fan-out and in the fan-in of their data pins.
proc loop_cells {registers} {
  set inside [fanout_cone $registers]
  set back [fanin_cone $registers]
  set cells $registers
  dict for {inst unused} $inside {
    if {[dict exists $back $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}
