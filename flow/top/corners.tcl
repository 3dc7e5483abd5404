define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat $::env(LIBS_$corner) $::env(CLOCK_LIBS_$corner) $::env(MACRO_LIBS) $::env(SLICE_LIB_$corner)] {
    read_liberty -corner $corner $file
  }
}
