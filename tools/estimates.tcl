# Wire estimates that foretell extraction
# laypnr prices clock trunks by their routing layers and ignores set_wire_rc -clock. With the
# platform's extraction rules read, its placement and global-route estimates of the clock arrivals
# come within 5 ps (one standard deviation) of the sign-off extraction at SS, where the layer values
# alone left them 10 ps apart and 25 ps later on average.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
