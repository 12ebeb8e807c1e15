# A diode beside each input port of the kinds that the 1.0 abstract or the kept layout's showed
# over the kit's antenna ratio, placed before global placement instead of in the ECO stage
set pin_diode_ports {ring_in ring_shift ring_update scan_in* accept_event*}
