# ============================================================================
# views.tcl
# Timing model and abstract of the final block
# ============================================================================

source $::env(FLOW_SCRIPTS)/view_session.tcl

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------

proc prepend_line {path line} {
  set file [open $path r]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file "$line\n$text"
  close $file
}

set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set origin "written by make views (flow/scripts/views.tcl) from run $::env(VIEWS_RUN), commit $::env(VIEWS_COMMIT)"

set library $views/yuv_sampler_$corner.lib
write_timing_model -library_name yuv_sampler_$corner $library
prepend_line $library "/* yuv_sampler_$corner.lib: timing model at [string toupper $corner], $origin */"

if {$corner eq "ss"} {
  set abstract $views/yuv_sampler.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  prepend_line $abstract "# yuv_sampler.lef: abstract, $origin"
}
