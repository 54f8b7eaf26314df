# the router's own repair settings: slack beyond each repair's target is given back for area, and a
# percent of period is priced at 0.6% of area far from the target, half the router's default
set_opt_config -spend_slack 1
set_opt_config -area_per_period 0.6
