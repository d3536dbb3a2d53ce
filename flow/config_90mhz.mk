# Layout settings for the 90 MHz speed grade

# The grade is the derivative laid out anew in the same frozen outline, with
# the same spine, lane feeds, chains and spare grid; only its constraints,
# which the build passes as the SDC, set the 11.111 ns period.
include $(dir $(lastword $(MAKEFILE_LIST)))config_full_rate.mk
