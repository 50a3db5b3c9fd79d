# The write side ignores the readout reset's request and keeps retiring
# records until the acknowledge arrives.
s/^\(  assign write_idle = write_request\) | write_sees_request\( | write_sees_acknowledge;\)$/\1\2/
