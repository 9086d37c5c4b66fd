# Nets that a metal change makes or reroutes keep to the change's layers
set_net_routing -layers $change_layers [lmap name $routed { get_nets [string map {\\ ""} $name] }]
