set passed 0
set failed 0

proc result {name ok figure} {
  if {$ok} {
    puts "PASS $name: $figure"
    incr ::passed
  } else {
    puts "FAIL $name: $figure"
    incr ::failed
  }
}

# A check whose figure can't be read fails with the error in place of the figure.
proc check {name body} {
  if {[catch {uplevel #0 $body} answer]} {
    result $name 0 "can't be read ([lindex [split $answer \n] 0])"
  } else {
    result $name {*}$answer
  }
}
