# LIBRARIES

# Slow and fast views of the three flavors. The memories have a typical view only, which serves both corners.
# A script that wants one corner alone sets library_corners first.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists ::library_corners]} {
  set ::library_corners {slow SS fast FF}
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held at 1, as in shift mode,
# so every register behind a clock gate goes untimed there ('signoff help closing', traps for asap7).
# The cell's falling arc from CLK to GCLK carries the condition (ENA) + (!ENA * SE); without it the
# gated registers keep their clock in shift mode, and in func mode, with SE at 0, nothing changes.
# A session that times shift mode sets ::library_icg_dir, and reads the sequential libraries from
# run-time copies there, which leave that condition out.
proc sequential_library {path} {
  if {![info exists ::library_icg_dir]} {
    return $path
  }
  file mkdir $::library_icg_dir
  set copy $::library_icg_dir/[file tail $path]
  if {![file exists $copy]} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kept [lsearch -all -inline -exact -not $lines {        when : "(ENA) + (!ENA * SE)";}]
    if {[llength $kept] == [llength $lines]} {
      error "$path has no clock-gate condition (ENA) + (!ENA * SE)"
    }
    # Sessions side by side may write the same copy, so each writes its own and renames it.
    set file [open $copy.[pid] w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

define_corners {*}[dict keys $::library_corners]
foreach {corner process} $::library_corners {
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner [sequential_library $library_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib]
  }
  read_liberty -corner $corner $library_dir/fakeram7_256x256.lib
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
}
