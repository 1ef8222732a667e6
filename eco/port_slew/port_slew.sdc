# Port slew ECO: the output ports' edge limit
# Read after each mode's own file by the ECO's sign-off configuration
# only, so that sign-off's electrical check holds every output port to
# 100 ps at each corner with the constraints' 10 fF load. The block's
# input budgets assume a BUFx4_ASAP7_75t_L at each input, about 37 ps
# at SS into 10 fF, and its outputs give its neighbours an edge of the
# same class, with room for a short wire between the last buffer and
# the pin. Units are the libraries' (ps).
set_max_transition 100 [all_outputs]
