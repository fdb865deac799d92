# Router sessions that write the hand-off views

# The top's timing model leaves out its exceptions that end at a clock or a
# port (LPN-0006). Those at a clock bound the bridge's crossings, which lie
# inside the block and make no arc of the model, and without the scan
# outputs' setup exception their clock-to-output arcs keep their real delay,
# which is what the next level times them by.

# In the top's sessions the partitions are timed by their Liberty views, so
# the constant that case analysis puts on scan_en stops at their pins
# (STA-3793). No constraint that the sessions write depends on it, since the
# partitions' registers are no sinks of the top's mean clock arrival.
PNR_VIEW_FLAGS := --allow LPN-0006 --allow STA-3793
run_pnr_views = $(PNR) $(PNR_VIEW_FLAGS) $(PNR_FLAGS) $(1)
