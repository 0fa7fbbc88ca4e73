# Global routing over the pin-access share (laypnr)
#
# The router's congestion table counts a gcell edge as overflowing once its
# routes exceed the capacity left after the layer adjustments, the share kept
# for pin access. Where every such edge still has free tracks, the router says
# so in one line of its log. This reads that line; the route stage decides.

# the edges and tracks over the share, if the router states that all have free tracks; else {}
proc route_share_overflow {log} {
  if {[regexp -line {\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.} \
        $log -> edges tracks]} {
    return [list $edges $tracks]
  }
  return {}
}
