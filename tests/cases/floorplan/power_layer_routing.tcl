# Signal routing allowed up to M9, which carries power only
set max_routing_layer M9
