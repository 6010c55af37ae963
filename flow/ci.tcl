# Runs every CI step, even after a failure, and closes with one count line.
set steps {function place check-floorplan eqcheck early}
set passed 0
set failed 0

foreach step $steps {
    puts "=== $step"
    if {[catch {exec make --no-print-directory $step >@ stdout 2>@ stderr} message]} {
        puts "FAILED: $step"
        incr failed
    } else {
        incr passed
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
