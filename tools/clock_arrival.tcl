# Early and late arrival (time units) of the rising clock at a pin, at one corner, as {clock early late};
# empty if none.
proc ::clock_pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}
