# Module names left in a renamed copy

# RENAMED_CELLS holds MODULE=CELL pairs, one for each cell that the copies
# name apart from its module. A word of a copy that is a module's name, or
# a name made from it (mbf_tile_func_slow_1p08V_125C, mbf_tile_DEF_FILL),
# is left over from the layout. Words of the cell's own name are not.
proc module_names {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set words {}
  foreach pair $::env(RENAMED_CELLS) {
    lassign [split $pair =] module cell
    set pattern "(?:^|\[^\[:alnum:\]_\$\])(${module}(?:_\[\[:alnum:\]_\$\]*)?)(?!\[\[:alnum:\]_\$\])"
    foreach {match word} [regexp -all -inline -- $pattern $text] {
      if {$word ne $cell && ![string match ${cell}_* $word]} {
        lappend words $word
      }
    }
  }
  return [lsort -unique $words]
}
