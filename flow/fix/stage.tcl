# A stage of the 1.1 ECO or of the flow, run for release 1.4 with the SDC of
# constraints/inari_trg_fix read after the level's own wherever the stage
# reads its SDC

rename read_sdc read_level_sdc
proc read_sdc {args} {
  read_level_sdc {*}$args
  foreach file [lsort [glob constraints/inari_trg_fix/*.sdc]] {
    read_level_sdc $file
  }
}
source $::env(FIX_STAGE)
