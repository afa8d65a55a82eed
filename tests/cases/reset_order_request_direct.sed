/assign core_reset_request_n = /,/;/c\    assign core_reset_request_n = pix_rst_n & (reset_release | test_mode);
