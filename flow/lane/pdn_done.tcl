# Lane power grid checks

# Turn Metal5 back to the kit's direction
[[ord::get_db_tech] findLayer Metal5] setDirection HORIZONTAL

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS
