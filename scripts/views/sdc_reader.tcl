# Reads a mode's SDC one command at a time and keeps a standalone copy of what it applied: files and
# procedures inlined, branches resolved, variables replaced by their text, comments kept. Port delays
# that count from at_mean_arrival become plain figures, port by port, against their clock at the
# loaded corner. Names that match nothing in this layout are dropped from the copy and listed.

namespace eval sdc_reader {
  variable lines {}
  variable held {}
  variable paragraph_written 0
  variable paragraph_procs 0
  variable texts [dict create]
  variable sides [dict create]
  variable procs [dict create]
  variable figures {}
  variable absent {}
  variable skip_commands {}
}

# SCRIPT ITEMS
proc sdc_reader::items {text} {
  set result {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend result [list blank ""]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend result [list comment $trimmed]
        continue
      }
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete "$pending\n"]} {
      lappend result [list command [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "sdc_reader: unfinished command: $pending"
  }
  return $result
}

# WORDS
# Each word is {expand text}; a trailing ;# comment comes back as the word {comment TEXT}.
proc sdc_reader::words {command} {
  regsub -all {\\\n[ \t]*} $command " " command
  set result {}
  set length [string length $command]
  set at 0
  while {$at < $length} {
    set char [string index $command $at]
    if {[string is space $char]} {
      incr at
      continue
    }
    if {$char eq ";"} {
      set rest [string trim [string range $command $at+1 end]]
      if {[string index $rest 0] ne "#"} {
        error "sdc_reader: more than one command on a line: $command"
      }
      lappend result [list comment $rest]
      break
    }
    set expand 0
    if {[string range $command $at $at+2] eq "\{*\}"} {
      set expand 1
      incr at 3
      set char [string index $command $at]
    }
    set start $at
    if {$char eq "\{"} {
      set depth 0
      for {} {$at < $length} {incr at} {
        set char [string index $command $at]
        if {$char eq "\\"} {
          incr at
        } elseif {$char eq "\{"} {
          incr depth
        } elseif {$char eq "\}"} {
          incr depth -1
          if {$depth == 0} break
        }
      }
      incr at
    } elseif {$char eq "\""} {
      incr at
      while {$at < $length && [string index $command $at] ne "\""} {
        if {[string index $command $at] eq "\\"} { incr at }
        incr at
      }
      incr at
    } else {
      set depth 0
      for {} {$at < $length} {incr at} {
        set char [string index $command $at]
        if {$char eq "\\"} {
          incr at
        } elseif {$char eq "\["} {
          incr depth
        } elseif {$char eq "\]"} {
          incr depth -1
        } elseif {$depth == 0 && ([string is space $char] || $char eq ";")} {
          break
        }
      }
    }
    lappend result [list $expand [string range $command $start $at-1]]
  }
  return $result
}

# The value of a word, as the interpreter at global level sees it.
proc sdc_reader::value {word} {
  if {[string index $word 0] eq "\{"} {
    return [string range $word 1 end-1]
  }
  if {[string index $word 0] eq "\""} {
    set word [string range $word 1 end-1]
  }
  uplevel #0 [list subst $word]
}

# The text of a word with each variable replaced by the text that set it.
proc sdc_reader::resolve {word} {
  variable texts
  if {[string index $word 0] eq "\{"} {
    return $word
  }
  set result ""
  while {[regexp -indices {\$(\{[^\}]*\}|(?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)} $word match name]} {
    lassign $match from to
    set key [string trimleft [string trim [string range $word {*}$name] "\{\}"] :]
    if {[string index $word $to+1] eq "("} {
      error "sdc_reader: array variables are not handled: $word"
    }
    if {[dict exists $texts $key]} {
      set text [dict get $texts $key]
    } elseif {[uplevel #0 [list info exists ::$key]]} {
      set text [uplevel #0 [list set ::$key]]
      if {[llength $text] != 1 || [string first " " $text] >= 0} {
        set text "{$text}"
      }
    } else {
      error "sdc_reader: no variable $key in $word"
    }
    append result [string range $word 0 $from-1] $text
    set word [string range $word $to+1 end]
  }
  append result $word
}

# NAMES ABSENT FROM THE LAYOUT
# Drops from [get_ports {...}], [get_pins {...}] and [get_clocks {...}] the names that match nothing; an
# empty query, or a -clock, -master_clock or -source that names nothing, drops the whole command.
proc sdc_reader::present {text} {
  variable absent
  set result ""
  while {[regexp -indices {\[(get_ports|get_pins|get_clocks|get_cells) +(\{[^\}]*\}|[^\]\s]+)\]} $text match kind names]} {
    lassign $match from to
    set query [string range $text {*}$kind]
    set patterns [string trim [string range $text {*}$names] "\{\}"]
    set kept {}
    foreach pattern $patterns {
      if {[llength [$query -quiet $pattern]]} {
        lappend kept $pattern
      } else {
        lappend absent "$query $pattern"
      }
    }
    if {![llength $kept]} {
      return ""
    }
    if {[llength $kept] == [llength $patterns]} {
      set names_text [string range $text {*}$names]
    } else {
      set names_text "\{[join $kept]\}"
    }
    append result [string range $text 0 $from-1] "\[$query $names_text\]"
    set text [string range $text $to+1 end]
  }
  append result $text
  foreach option {-clock -master_clock} {
    if {[regexp "(?:^|\\s)$option +(\\S+)" $result -> clock] && [string index $clock 0] ne "\["} {
      if {![llength [get_clocks -quiet $clock]]} {
        lappend absent "clock $clock"
        return ""
      }
    }
  }
  return $result
}

# OUTPUT
proc sdc_reader::write_line {text} {
  variable lines
  variable held
  variable paragraph_written
  foreach comment $held {
    lappend lines $comment
  }
  set held {}
  lappend lines $text
  set paragraph_written 1
}

proc sdc_reader::end_paragraph {} {
  variable lines
  variable held
  variable paragraph_written
  variable paragraph_procs
  # Comments over variables and branches alone go with them; those over a procedure keep its reason.
  if {[llength $held] && $paragraph_procs} {
    lappend lines {*}$held
    set paragraph_written 1
  }
  set held {}
  if {$paragraph_written && [lindex $lines end] ne ""} {
    lappend lines ""
  }
  set paragraph_written 0
  set paragraph_procs 0
}

# COMMANDS
proc sdc_reader::run {text} {
  variable held
  foreach item [items $text] {
    lassign $item kind body
    switch $kind {
      blank { end_paragraph }
      comment { lappend held $body }
      command { command $body }
    }
  }
}

proc sdc_reader::command {text} {
  variable texts
  variable sides
  variable procs
  variable paragraph_procs
  variable skip_commands
  set words [words $text]
  set trailing ""
  if {[lindex $words end 0] eq "comment"} {
    set trailing " ;[lindex $words end 1]"
    set words [lrange $words 0 end-1]
  }
  set name [lindex $words 0 1]
  set arguments [lmap word [lrange $words 1 end] { lindex $word 1 }]

  switch -- $name {
    source {
      set file [value [lindex $arguments 0]]
      if {[string match /opt/* $file]} {
        uplevel #0 [list source $file]
      } else {
        set channel [open $file]
        set body [::read $channel]
        close $channel
        run $body
      }
    }
    set {
      if {[llength $arguments] != 2} {
        error "sdc_reader: set takes a name and a value here: $text"
      }
      lassign $arguments variable word
      set value [value $word]
      uplevel #0 [list set ::$variable $value]
      if {[regexp {^\[at_mean_arrival +(.+)\]$} $word -> clock_word]} {
        set clock [value $clock_word]
        set reference ""
        if {[set at [lsearch -exact $value -reference_pin]] >= 0} {
          set reference [lindex $value $at+1]
        }
        dict set sides $variable [list $clock $reference]
        dict unset texts $variable
      } else {
        dict set texts $variable [resolve $word]
        dict unset sides $variable
      }
    }
    if {
      set clauses $arguments
      while {[llength $clauses]} {
        set clauses [lassign $clauses first]
        if {$first eq "else"} {
          run [string trim [value [lindex $clauses 0]]]
          break
        }
        if {$first eq "elseif"} {
          set clauses [lassign $clauses first]
        }
        set clauses [lassign $clauses body]
        if {[lindex $clauses 0] eq "then"} {
          set clauses [lassign $clauses then body]
        }
        if {[uplevel #0 [list expr [value $first]]]} {
          run [string trim [value $body]]
          break
        }
      }
    }
    proc {
      uplevel #0 $text
      lassign $arguments proc_name formals body
      dict set procs $proc_name [list [value $formals] [string trim [value $body]]]
      incr paragraph_procs
    }
    default {
      if {[dict exists $procs $name]} {
        lassign [dict get $procs $name] formals body
        if {[llength $formals] != [llength $arguments]} {
          error "sdc_reader: $name takes [llength $formals] arguments: $text"
        }
        foreach formal $formals word $arguments {
          uplevel #0 [list set ::$formal [value $word]]
          dict set texts $formal [resolve $word]
        }
        run $body
      } elseif {$name in $skip_commands} {
        return
      } else {
        constraint $words $trailing
      }
    }
  }
}

# A constraint command: applied, and copied with its figures.
proc sdc_reader::constraint {words trailing} {
  variable sides
  variable figures
  set name [lindex $words 0 1]
  set parts [list $name]
  set side ""
  foreach word [lrange $words 1 end] {
    lassign $word expand text
    if {$expand} {
      if {![regexp {^\$([A-Za-z0-9_]+)$} $text -> variable] || ![dict exists $sides $variable]} {
        error "sdc_reader: only a port side of at_mean_arrival may be expanded: [join [lmap w $words {lindex $w 1}]]"
      }
      set side $variable
      lappend parts "@SIDE@"
    } else {
      lappend parts [resolve $text]
    }
  }
  set text [present [join $parts " "]]
  if {$text eq ""} {
    return
  }

  if {$side eq ""} {
    uplevel #0 $text
    write_line $text$trailing
    return
  }

  # PORT DELAY FROM THE MEAN ARRIVAL
  if {$name ni {set_input_delay set_output_delay}} {
    error "sdc_reader: a port side only goes to set_input_delay or set_output_delay: $text"
  }
  lassign [dict get $sides $side] clock reference
  set flags {}
  set positional {}
  foreach word [lrange [words $text] 1 end] {
    set word [lindex $word 1]
    if {$word eq "@SIDE@"} continue
    if {[string index $word 0] eq "-" && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "sdc_reader: expected a delay and the ports: $text"
  }
  lassign $positional budget objects
  set extremes {}
  foreach extreme {max min} {
    if {"-$extreme" in $flags} {
      lappend extremes $extreme
    }
  }
  if {![llength $extremes]} {
    set extremes {max min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  foreach extreme $extremes {
    if {$reference eq ""} {
      set applied [list $name -clock $clock -$extreme {*}$flags $budget]
      uplevel #0 "[join $applied] $objects"
      write_line "[join $applied] $objects$trailing"
    } else {
      set applied [list $name -clock $clock -reference_pin $reference -$extreme {*}$flags $budget]
      uplevel #0 "[join $applied] $objects"
      set key @F[llength $figures]@
      set ports [lmap port [uplevel #0 [list subst $objects]] { get_full_name $port }]
      lappend figures [list $key $name $clock $extreme $budget $reference $ports]
      write_line "[join [list $name -clock $clock -$extreme {*}$flags]] $key $objects$trailing"
    }
  }
}

# FIGURES AT THE LOADED CORNER
# An input delay counts from the reference register's clock arrival, late for -max and early for -min.
# An output delay's required time counts from it, early for -max (setup) and late for -min (hold).
proc sdc_reader::arrival {pin clock} {
  set clock_name [sta::get_name [get_clocks $clock]]
  with_output_to_variable report {report_arrival -digits 6 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
    error "sdc_reader: no rising arrival of $clock_name at [get_full_name $pin]"
  }
  set rise [lindex [[get_clocks $clock] waveform] 0]
  if {[info commands sta::time_sta_ui] ne ""} {
    set rise [sta::time_sta_ui $rise]
  }
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

# Worst slack of the paths from an input or to an output, by the clock of their path group.
proc sdc_reader::port_slacks {port direction extreme} {
  set side [expr {$direction eq "set_input_delay" ? "-from" : "-to"}]
  set result {}
  foreach path [find_timing_paths $side [get_ports $port] -path_delay $extreme -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    dict set result [get_name $clock] [get_property $path slack]
  }
  return $result
}

# COMMON PATH CREDIT
# With -reference_pin the timer credits the clock path that the reference register shares with the
# register at the far end (clock reconvergence pessimism), path by path. A figure against the clock
# port has no such path, so each port's figure carries the credit of its worst path: its worst slack
# with the credit less its worst slack without it. Moving a port delay moves every path of that port
# alike, so the port's worst slack comes out exactly.
proc sdc_reader::port_credits {} {
  variable figures
  set slacks [dict create]
  foreach enabled {1 0} {
    set ::sta_crpr_enabled $enabled
    foreach figure $figures {
      lassign $figure key name clock extreme budget reference ports
      foreach port $ports {
        dict set slacks $enabled $key $port [port_slacks $port $name $extreme]
      }
    }
  }
  set ::sta_crpr_enabled 1

  set credits [dict create]
  foreach figure $figures {
    lassign $figure key name clock extreme budget reference ports
    foreach port $ports {
      set with [dict get $slacks 1 $key $port]
      set without [dict get $slacks 0 $key $port]
      set credit ""
      dict for {group slack} $with {
        if {![dict exists $without $group]} {
          error "sdc_reader: $port $extreme has a $group path only with the common path credit"
        }
        set group_credit [expr {$slack - [dict get $without $group]}]
        if {$credit ne "" && abs($group_credit - $credit) > 0.002} {
          error "sdc_reader: $port $extreme: the common path credit differs by clock ($with against $without), so one figure can't carry it"
        }
        set credit $group_credit
      }
      dict set credits $key $port [expr {$credit eq "" ? 0.0 : $credit}]
    }
  }
  return $credits
}

# One line per port: key, port, figure, credit, clock, extreme, budget, latency and reference pin.
# The credit lowers a -max figure and raises a -min one, as both widen the port's window.
proc sdc_reader::figure_values {} {
  variable figures
  set credits [port_credits]
  set result {}
  foreach figure $figures {
    lassign $figure key name clock extreme budget reference ports
    lassign [arrival $reference $clock] early late
    if {$name eq "set_input_delay"} {
      set latency [expr {$extreme eq "max" ? $late : $early}]
      set figure_value [expr {$budget + $latency}]
    } else {
      set latency [expr {$extreme eq "max" ? $early : $late}]
      set figure_value [expr {$budget - $latency}]
    }
    foreach port $ports {
      set credit [dict get $credits $key $port]
      set port_value [expr {$extreme eq "max" ? $figure_value - $credit : $figure_value + $credit}]
      lappend result [list $key $port [format %.3f $port_value] [format %.3f $credit] $clock $extreme $budget \
        [format %.3f $latency] [get_full_name $reference]]
    }
  }
  return $result
}

# ENTRY
proc sdc_reader::load {file} {
  variable lines
  set lines {}
  set channel [open $file]
  set body [::read $channel]
  close $channel
  run $body
  end_paragraph
  while {[llength $lines] && [lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  return [join $lines \n]
}

proc sdc_reader::absent_names {} {
  variable absent
  lsort -unique $absent
}
