# Lines that the bench of release 1.6 must print on release 1.5's RTL (make eco2-tests-on-release)
^FAIL  bench        11 of 16 items passed
fail run/test=config_change: .*update count at LIMIT 5000
fail run/test=reset_apb: .*sts_busy fell
fail run/test=reset_core: .*CFG_PENDING read 0
fail run/test=reset_both: .*onto an empty copy: relative error
fail run/test=equal_rebuild: 
