define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat $::env(LIBS_$corner) $::env(CLOCK_LIBS_$corner) $::env(MACRO_LIBS) $::env(SLICE_LIB_$corner)] {
    read_liberty -corner $corner $file
  }
}

# the slice's own tree from its clock pin at each corner with the 5% derates, written with the slice's views
# from the routed slice that the top places: the mean of its registers, the earliest early and latest late
# arrival, and the lowest and highest mean arrival; its pins lead the strip's registers by the mean at SS
set slice_tree {}
foreach corner {SS FF} {
  source $::env(SLICE_CLOCK_$corner)
}
