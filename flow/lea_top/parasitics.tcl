# FLAT DATABASE PARASITICS
# The top's database is rebuilt flat from DEF after its global route stage, so
# its cell names hold the hierarchy's slashes. read_spef walks a name down the
# hierarchy at each slash and finds no cell inside a module of a flat database:
# in run T29 it left 40,560 of 50,917 drivers unannotated, with a warning for
# the first thousand only. On a flat database each SPEF is read with another
# hierarchy separator, so that every name is looked up whole.
if {[info commands read_spef_by_path] eq ""} {
  rename read_spef read_spef_by_path
}

proc read_spef {args} {
  if {[llength [[ord::get_db_block] getModInsts]] > 0} {
    return [read_spef_by_path {*}$args]
  }
  set file [lindex $args end]
  set channel [file tempfile flat .spef]
  close $channel
  exec sed {1,20 s/^\*DIVIDER \/$/*DIVIDER |/} $file > $flat
  set_hierarchy_separator |
  set status [catch {read_spef_by_path {*}[lrange $args 0 end-1] $flat} message]
  set_hierarchy_separator /
  file delete $flat
  if {$status} { error $message }
}
