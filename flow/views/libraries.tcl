# The kit's clock gates time CLK to GCLK only when "(ENA) + (!ENA * SE)". With SE held at 1, as in
# shift mode, OpenSTA then passes no clock edge and leaves every gated register untimed. The views
# are written and read with run-time copies of the sequential libraries without that condition.
proc corner_libraries {tag} {
  global platform_dir threshold_flavors macro_libs
  set libs {}
  foreach flavor $threshold_flavors {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_*.lib*]] {
      if {[string match *_SEQ_* $lib]} {
        set lib $::env(VIEWS_LIBERTY)/[file tail $lib]
        if {![file exists $lib]} {
          error "no run-time copy $lib"
        }
      }
      lappend libs $lib
    }
  }
  return [concat $libs $macro_libs]
}
