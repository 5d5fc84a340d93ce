# Kit Liberty of one corner (SS, TT or FF), as the flow and sign-off read it

# Take the dated files that the platform's config.mk names. A glob on the
# corner alone also picks up a later SIMPLE RVT file at FF, and the session
# then holds two libraries of one name.
proc kit_liberty {platform corner} {
  set files {}
  foreach flavour {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "kit Liberty: [llength $found] files for $group $flavour $corner $date"
      }
      lappend files {*}$found
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
  return $files
}
