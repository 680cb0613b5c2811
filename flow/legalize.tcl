# legalize the global placement, for the checks that CI runs on it
read_db $::env(PLACE_IN)

detailed_placement
check_placement -verbose

write_db $::env(PLACE_OUT)
