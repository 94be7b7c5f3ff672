# Top-level spare cell groups

# Set the top's control units and grid
# The channels hold the top's cells, so the coarser grid leaves groups over for the
# framer, register file, trigger, event log, readout and APB slave.
set spare_units {u_framer.* u_regs.* u_trigger.* u_event_log.* u_readout.* u_apb_slave.*}
set spare_pitch 55.0
set out $results

source [file join [file dirname [info script]] .. part spares.tcl]
