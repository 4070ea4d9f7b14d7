# Shared setup of the target checks

set ::metrics_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::metrics_srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# Liberty of one corner, in the list that the flow reads
proc liberty_files {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::metrics_libs/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
    }
    lappend files $::metrics_libs/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach sram $::metrics_srams {
    lappend files $::metrics_libs/$sram.lib
  }
  return $files
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}

proc load_design {corner database} {
  suppress_message STA 1212
  foreach file [liberty_files $corner] {
    require_file $file
    read_liberty $file
  }
  require_file $database
  read_db $database
}

proc metrics_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Cell classes
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc standard_cell {master} {
  return [expr {![$master isBlock] && [string match CORE* [$master getType]]}]
}

proc footprint_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Verdict lines: every check ends with one line that starts with its name and
# PASS or FAIL. Any Tcl error in the body is turned into a FAIL line, so that
# a missing input or an unreadable database never passes.
proc run_check {name body} {
  set ::metrics_name $name
  set ::metrics_failed 0
  if {[catch {uplevel #0 $body} message]} {
    puts "$name FAIL error: $message"
    exit 1
  }
  exit [expr {$::metrics_failed ? 1 : 0}]
}

proc verdict {pass text} {
  if {!$pass} {
    set ::metrics_failed 1
  }
  puts "$::metrics_name [expr {$pass ? "PASS" : "FAIL"}] $text"
}
