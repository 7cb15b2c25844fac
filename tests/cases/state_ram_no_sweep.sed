# leaves the state RAM unwritten until the sequencer's first visit
s/assign ram_write = ~sweep_done | visit_write;/assign ram_write = visit_write;/
