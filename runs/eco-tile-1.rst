Port buffers by the repair round, stopped
=========================================

After the first sign-off of the tile (run signoff-tile-1) the repair round
was given a buffer on every port whose net reaches a cell other than a
buffer. It found 364 such ports, since it counts flops that drive an output
port directly, where sign-off had named 8. The buffers went in with
insert_buffer, detailed placement moved their neighbours, and the wires of
1,193 nets were removed and routed again::

    364 ports without a buffer: bus_in_valid {bus_out_data[0]} ...
    eco: 369 cells added, 1193 nets to route again
    [INFO DRT-0199]   Number of violations = 1153.
    [INFO DRT-0199]   Number of violations = 317.
    [INFO DRT-0199]   Number of violations = 314.

Each round took 10 to 20 minutes at four threads beside the top's detailed
routing, and the third made no progress, so the run was stopped. The repair
round now only lists the ports without a buffer (ECO_PORT_BUFFERS = 0), and
the tile was finished from its filled database with nothing repaired and
extraction in a session of its own (run signoff-tile-2). The port buffers
belong before routing, where the flow can place them with the rest; that is
the fix for the next pass, and port_buffers stays open until then.
