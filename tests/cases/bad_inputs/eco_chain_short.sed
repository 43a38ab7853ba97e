# Eight registers of the chain from scan_in[0] taken out of a netlist, so
# that the chains can no longer be kept within one flop.
/\\u_patgen\.wd_tdata\[72\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.wd_tdata\[73\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[27\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[26\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[30\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[5\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[0\]\$_DFFE_PP_  (/,/);/d
/\\u_patgen\.stream_state\[4\]\$_DFFE_PP_  (/,/);/d
