# SETUP REPAIR
# Global placement leaves minimum-size gates on wires that cross a region
# (a nor2_1 on 800 um took 1.5 ns), and repair_design acts only beyond the
# Liberty slew and capacitance limits. Setup is repaired here, so that the
# placed design is judged with drivers sized for their wires. Detailed
# placement then legalizes the new cells.
repair_timing_helper -setup
