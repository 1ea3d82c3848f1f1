name,figure,value
bbrx,hold_slack_ns,0.066724
bbrx,period_ns,8.398
bbrx,setup_slack_ns,0.432924
