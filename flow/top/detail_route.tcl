# Detailed routing until clean

# Route in detail, calling the router again while violations are left, at most three times
# One call can stop with violations that the next call clears, starting from the wires that it left.
proc route_again {file} {
  global route_iterations
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $file -droute_end_iter $route_iterations
    set left [detailed_route_num_drvs]
    puts "route: router call $call leaves $left violations"
    if {$left == 0} {
      break
    }
  }
  return $left
}
