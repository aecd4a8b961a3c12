# stevia_cls routing

# Global routing keeps a quarter of each layer's tracks in reserve, as the
# platform does, and a third on M2, which the cells' pins crowd.
set route_adjustments {M2 0.33 M3-M7 0.25}
