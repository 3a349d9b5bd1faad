# FILL MASTERS
# Each implant takes fillers of its own flavour (DPL-0050 with LVT fillers
# alone), so every listed filler comes in each flavour that the kit has.
proc fill_masters {cells} {
  set masters {}
  foreach cell $cells {
    foreach flavour {L R SL} {
      set name [regsub {_[A-Z]+$} $cell "_$flavour"]
      if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $masters} {
        lappend masters $name
      }
    }
  }
  return $masters
}
