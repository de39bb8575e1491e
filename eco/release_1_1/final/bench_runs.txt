# Release 1.1 runs of the final slice bench, added to those of release 1.0
+test=weak_off
+test=third_band,integrator_hold,limits,restart_inflight
+test=ramp,ramp_off,weak_track
+test=rate_change,toggle,loop_shifts
+test=restart,reacquire,reacquire_slow,reacquire_short
+test=losses,double_drop
