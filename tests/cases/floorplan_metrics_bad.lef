# ============================================================================
# floorplan_metrics_bad.lef : abstract of the bad tile floorplan
# ============================================================================
VERSION 5.8 ;
MACRO xbar_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
END xbar_tile
END LIBRARY
