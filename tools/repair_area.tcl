# the router's own repair setting: slack beyond each repair's target is given back for area
set_opt_config -spend_slack 1
