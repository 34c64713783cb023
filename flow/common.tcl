# Layout helpers

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Bank names such as u_gram3 may sit at any depth, with . or / between levels.
proc find_bank {bank} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\\\\\])${bank}(\[./\\\\\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bank $bank matches [llength $found] macros, expected exactly one"
  }
  return [lindex $found 0]
}

proc layout_elements {} {
  if {$::gram_layout eq "columns"} {
    return $::layout_columns
  }
  if {$::gram_layout eq "rows"} {
    return $::layout_rows
  }
  error "GRAM_LAYOUT is $::gram_layout, expected columns or rows"
}

proc column_banks {name} {
  foreach element [layout_elements] {
    if {[lindex $element 0] eq "column" && [lindex $element 1] eq $name} {
      return [lindex $element 4]
    }
  }
  return {}
}

proc read_slow_corner {} {
  foreach lib $::slow_liberty {
    read_liberty $lib
  }
}

# turn {width 0.12 pitch 5.4} into -width 0.12 -pitch 5.4
proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}
