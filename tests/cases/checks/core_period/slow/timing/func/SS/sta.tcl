# a test case of the core period check, with the command units in which the timing script writes the constraints
set_cmd_units -time ns -capacitance fF -resistance kohm
