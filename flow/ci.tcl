# Runs every CI step, even after a failure, and closes with one count line.
# The checks on the RTL run beside the flow, since they share no files.
set passed 0
set failed 0

proc finish {step status} {
    global passed failed
    if {$status} {
        puts "FAILED: $step"
        incr failed
    } else {
        incr passed
    }
}

file mkdir build/ci
set function_log build/ci/function.log
set function_run [open "|make --no-print-directory function THREADS=4 > $function_log 2>@1" w]

foreach step {tools units unit-bad-cases bench-bad-cases place check-floorplan equivalence early} {
    puts "=== $step"
    finish $step [catch {exec make --no-print-directory $step >@ stdout 2>@ stderr}]
}

# Function checks: wait for the background run and show its report
puts "=== function"
set status [catch {close $function_run}]
set log [open $function_log]
puts [read $log]
close $log
finish function $status

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
