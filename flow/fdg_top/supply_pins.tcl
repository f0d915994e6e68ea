# write_timing_model gives the supplies as plain input pins, which a chip
# would time as data inputs, so they are written again as supply pins
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "supply pins: no nominal voltage in $source"
}
regsub {\n(\s*nom_voltage\s*:[^\n]*)} $text "&\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern [string map [list SUPPLY $supply] {\n    pin\("SUPPLY"\) \{[^\}]*\}}]
  set supply_pin [string map [list SUPPLY $supply TYPE $type] {
    pg_pin("SUPPLY") {
      voltage_name : SUPPLY;
      pg_type : TYPE;
    }}]
  if {![regsub $pattern $text $supply_pin text]} {
    error "supply pins: no $supply pin in $source"
  }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
