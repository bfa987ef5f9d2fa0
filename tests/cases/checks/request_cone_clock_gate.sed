# the skid register's clock gate enabled by the output register's load, one endpoint on a clock gate
s/\.ENA(skid_n)/.ENA(load)/
