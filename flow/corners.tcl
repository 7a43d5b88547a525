# ------------------------------------------------------------------
# corners.tcl
# Slow and fast corners of the stages after placement
# ------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
