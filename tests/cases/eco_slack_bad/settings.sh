ECO_FROM='it_(base|step)'
ECO_TO='g_integrator\['
ECO_SLACK_MIN=4.5
