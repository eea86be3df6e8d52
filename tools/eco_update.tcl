# Target netlist into the routed design, with laypnr

# laypnr's update_netlist keeps every cell whose signal still serves and brings the target netlist's gates only
# where no net of the design already carries their signal
update_netlist $::env(ECO_TARGET)
