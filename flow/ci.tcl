# Runs every CI step, even after a failure, and closes with one count line.
# The checks on the RTL run beside the flow, since they share no files: the function checks at
# 1200 MHz, and the bench alone at 1.0625 GHz.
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
set function_run [open "|make --no-print-directory function GRADE=1200 THREADS=4 > $function_log 2>@1" w]
set bench_941_log build/ci/bench_941.log
set bench_941_run [open "|make --no-print-directory function GRADE=941 FUNCTION_CHECKS=lock,design,bench THREADS=2\
    > $bench_941_log 2>@1" w]

foreach step {tools units unit-bad-cases bench-bad-cases grade-tests grade-tests-bad-case place check-floorplan equivalence early} {
    puts "=== $step"
    finish $step [catch {exec make --no-print-directory $step GRADE=1200 >@ stdout 2>@ stderr}]
}

# Function checks: wait for the background runs and show their reports
foreach {step run log} [list function $function_run $function_log bench-941 $bench_941_run $bench_941_log] {
    puts "=== $step"
    set status [catch {close $run}]
    set file [open $log]
    puts [read $file]
    close $file
    finish $step $status
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
