set handle [open $env(OUT) w]
puts $handle "not a database"
close $handle
exit 0
