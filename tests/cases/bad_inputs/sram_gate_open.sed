s/^\( *\.enable *\)(ce)/\1(1'b1)/
