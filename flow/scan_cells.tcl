# Scan twin of a flip-flop master: DFFHQNxN -> SDFHxN and DFFLQNxN ->
# SDFLxN, same drive and threshold. Both keep the QN output, so the
# function in capture is unchanged. Empty for any other master.
proc scan_twin_name { master_name } {
  if { [regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}
