# Liberty by corner, LVT and RVT only; the register file has a typical view for both

define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner build/tech/lib/fakeregfile_128x64.lib
}
