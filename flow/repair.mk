# REPAIR MARGINS
# Slew is repaired on the placer's and the global router's wire estimates.
# On run 23 the extracted slew of the nets nearest the limit was 1.28 to
# 1.29 times the global route's estimate (record flow-14), so every repair
# aims 30% under the Liberty limit of 320 ps.
export SLEW_MARGIN = 30
# On run 24 the extracted slew of a net over the placement estimate rose
# with its loads: at most 1.49 times up to 32 loads, 1.67 up to 64, 1.86 up
# to 96 and 2.72 on the one net of 140 loads, which alone broke the limit
# after extraction (302 ps on a 111 ps estimate). Every net of 64 loads or
# fewer stayed at or under 237 ps (record flow-15).
export REPAIR_MAX_FANOUT = 64
