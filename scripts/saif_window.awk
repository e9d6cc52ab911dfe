# Fits a SAIF written over one window of a run (scripts/power_window.sv) to that window: awk -v start=PS
#
# The simulator counts toggles and high time from the dump on, but states DURATION from time zero to the run's
# end. DURATION becomes the window, from start to that end, and T0 the window less T1. Two kinds of scope break
# the SAIF grammar and are dropped: the package scopes beside the top scope (a file holds one), and the empty
# scope of each unnamed primitive inside a cell model ($unnamedudp1, a name that may not start with $).

BEGIN {
  if (start <= 0) {
    print "saif_window: no window start given" > "/dev/stderr"
    failed = 1
    exit 2
  }
}

# scopes dropped, up to their closing parenthesis
dropping {
  depth += gsub(/\(/, "(") - gsub(/\)/, ")")
  if (depth <= 0) dropping = 0
  next
}
/^ \(INSTANCE / && tops++ > 0 || /^[ \t]*\(INSTANCE \$/ {
  dropping = 1
  depth = gsub(/\(/, "(") - gsub(/\)/, ")")
  dropped++
  next
}

# duration and low time
/^\(DURATION [0-9]+\)$/ {
  window = substr($2, 1, length($2) - 1) - start
  if (window <= 0) {
    print "saif_window: the run ends before the window's start" > "/dev/stderr"
    failed = 1
    exit 2
  }
  printf "(DURATION %.0f)\n", window
  durations++
  next
}
index($0, "(T0 ") && durations {
  high = $0
  sub(/.*\(T1 /, "", high)
  sub(/\).*/, "", high)
  if (high + 0 > window + 0) {
    print "saif_window: line " NR ": high for longer than the window" > "/dev/stderr"
    failed = 1
    exit 2
  }
  sub(/\(T0 [0-9]+\)/, sprintf("(T0 %.0f)", window - high))
}

{ print }

END {
  if (failed) exit 2
  if (durations != 1 || tops < 1) {
    print "saif_window: " durations + 0 " DURATION lines and " tops + 0 " top scopes, expected one of each" > "/dev/stderr"
    exit 2
  }
  if (dropping) {
    print "saif_window: a dropped scope is not closed" > "/dev/stderr"
    exit 2
  }
  print "saif_window: " dropped + 0 " scopes dropped" > "/dev/stderr"
}
