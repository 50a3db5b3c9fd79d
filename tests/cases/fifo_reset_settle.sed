# The read side leaves idle as soon as the request falls, without the cycles
# in which the cleared write pointer crosses, so it reads with a stale one.
s/^\(  assign read_idle = read_request | read_sees_request | read_sees_acknowledge\) | (|request_history);$/\1;/
