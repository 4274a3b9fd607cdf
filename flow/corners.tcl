# LIBRARIES BY CORNER
# Setup is repaired at SS and hold at FF in one session. The SRAM views are typical only
# and stand in both corners.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
