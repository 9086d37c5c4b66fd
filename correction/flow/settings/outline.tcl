# Outline of the 1.6 final layout, die width and height in um, which the SoC
# has already placed
set held_die {168.804 219.510}
