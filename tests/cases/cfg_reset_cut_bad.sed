# Take a request at the first core edge that sees it, without waiting for its age
s/cfg_req & request_age\[1\] & axi_running/cfg_req \& axi_running/
