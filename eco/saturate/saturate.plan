# Gate plan of the ECO saturate on the spare cells of release 1.3
#
# saturate EVENT COUNT WIDTH: the count's increment is gated with the inverse
# of its all-ones state. revision BIT VALUE: the bit reads the tie output of
# that value.
saturate u_ingest.row_error_event u_control.row_errors 8
saturate u_ingest.frame_error_event u_control.frame_errors 8
saturate u_ingest.drop_event u_control.dropped 16
revision 0 1
