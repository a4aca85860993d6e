# Slow and fast corners for the stages from the clock tree on. The SRAMs have a typical
# view only, which serves both corners under the SDC's 10% macro derates.

set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
