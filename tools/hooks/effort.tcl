# placement and repair at the router's high effort
set_effort high
