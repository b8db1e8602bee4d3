# Buffers from repair and the scan flops join no supply net until the stored rules are applied again.
global_connect
