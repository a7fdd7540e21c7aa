# Technology and cell views at two corners

# Read the technology, the cells of every threshold flavour and the level's macros
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Read the slow corner for setup and the fast corner for hold, macros last
# The SRAM has a typical view only, which serves both corners under its 10% derate. A slice
# view named *_slow.lib has its fast twin beside it.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner \
        [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*] 0]
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {$corner eq "fast"} {
      set lib [regsub {_slow\.lib$} $lib _fast.lib]
    }
    read_liberty -corner $corner $lib
  }
}

# Keep repairs off the thin cells, the scan flops and the clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
