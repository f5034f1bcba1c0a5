# the post-route hold repair is cut out of its log, from its violation count to its buffer count
/^\[INFO RSZ-0046\]/,/^\[INFO RSZ-0032\]/d
