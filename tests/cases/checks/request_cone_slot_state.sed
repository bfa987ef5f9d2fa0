# the slot state's next value taken from the output register's load, one endpoint outside the allowed registers
s/_07_ (.A(fetch_valid)/_07_ (.A(load)/
