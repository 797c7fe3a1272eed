Layout pictures
===============

The pictures in this folder are generated and committed with their generator.
``layout_place_<rev>.png`` shows the placed design of a revision and
``congestion_place_<rev>.png`` its routing congestion estimated from the nets'
bounding boxes at the same point. Both are made by ``make images-<rev>`` (rules in
``tools/layout.mk``, drawing script ``flow/images.tcl``) from the database of
``make place-<rev>``.

``layout_route_<rev>.png`` and ``congestion_route_<rev>.png`` show the routed design and its global-route congestion, made by ``make images-route-<rev>`` (rules in ``mk/layout_views.mk``, drawing script ``flow/images_route.tcl``) from the database of ``make final-<rev>``.
