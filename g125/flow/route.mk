# Routing settings, 125 MHz speed grade
