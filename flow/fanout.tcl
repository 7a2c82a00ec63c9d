# FANOUT
# A second repair holds every net to REPAIR_MAX_FANOUT loads. Global
# placement's timing repair leaves buffers with up to 140 loads, whose
# extracted slew runs far over the placement estimate. The bound is set only
# after the first repair has buffered scan_en, because with it the resizer
# spent over 12 minutes on that one net of 19,995 loads without finishing.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design_helper
report_check_types -max_fanout -violators
