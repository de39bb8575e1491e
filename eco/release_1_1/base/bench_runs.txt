# Release 1.1 runs of the slice bench, added to those of release 1.0
+test=weak,loop_shifts
+test=framing,reacquire,reacquire_slow,reacquire_short
+test=partial,losses,double_drop
