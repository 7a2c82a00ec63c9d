s/^stuck_macros_2_9 .*/stuck_macros_2_9               214811/
s/^status_core_reset .*/status_core_reset              000002/
