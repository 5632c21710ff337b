# Cut a value change dump to a time window

# Usage: awk -v from_ps=N -v to_ps=M -f scripts/power_ratio.awk full.vcd > window.vcd
# Changes at or before from_ps become the initial values of the window. The caller must check that the run went on
# to to_ps, because a dump that stops early is closed at to_ps with its last values.

BEGIN {
  body = 0
  started = 0
  last_time = -1
}

# copy the header
!body {
  print
  if ($0 ~ /\$enddefinitions/) {
    body = 1
  }
  next
}

# handle a time step
/^#/ {
  time = substr($0, 2) + 0
  if (!started && time > from_ps) {
    print "#" from_ps
    print "$dumpvars"
    for (code in state) {
      print state[code]
    }
    print "$end"
    started = 1
  }
  if (started) {
    if (time > to_ps) {
      if (last_time < to_ps) {
        print "#" to_ps
      }
      finished = 1
      exit 0
    }
    print
    last_time = time
  }
  next
}

# keep the latest value of each signal until the window opens
{
  if (started) {
    print
  } else if ($0 ~ /^[01xzXZ]/) {
    state[substr($0, 2)] = $0
  } else if ($0 ~ /^[bBrR]/) {
    state[$2] = $0
  }
}

# close the window
END {
  if (finished) {
    exit 0
  }
  if (!started) {
    print "power_ratio.awk: the dump ends before " from_ps " ps" > "/dev/stderr"
    exit 1
  }
  if (last_time < to_ps) {
    print "#" to_ps
  }
}
