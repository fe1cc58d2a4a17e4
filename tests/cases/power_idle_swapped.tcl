# Bad input for the power-ratio check: a copy of the activity tables in which the idle run's
# tables are the full-load run's
#
# Arguments: the activity folder and the folder of the copy.

lassign $argv source copy
foreach run {full partial} {
  file mkdir [file join $copy $run]
  foreach table [glob [file join $source $run *.tsv]] {
    file copy -force $table [file join $copy $run]
  }
}
file mkdir [file join $copy idle]
foreach table [glob [file join $source full *.tsv]] {
  file copy -force $table [file join $copy idle]
}
