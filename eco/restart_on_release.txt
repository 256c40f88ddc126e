# Lines that the bench of release 1.7 must print on release 1.6's RTL (make eco3-tests-on-release)
^FAIL  bench        14 of 16 items passed
fail run/test=config_change: .*LIMIT switch, k [0-9]*: .* rebuilt, expected {6, 1, 2}
fail run/test=equal_rebuild: 
